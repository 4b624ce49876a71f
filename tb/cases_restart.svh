// Proxy restart cases
