// Channel cases
