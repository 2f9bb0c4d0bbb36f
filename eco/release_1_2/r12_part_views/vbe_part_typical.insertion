210.76
