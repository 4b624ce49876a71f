// Order tracker cases
