// Link and port cases
