// Split transaction cases
