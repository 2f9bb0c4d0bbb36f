171.70
