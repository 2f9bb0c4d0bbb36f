278.66
