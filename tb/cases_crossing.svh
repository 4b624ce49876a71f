// Crossing and reset cases
