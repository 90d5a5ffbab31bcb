# Reference model of the unfolder's data path
