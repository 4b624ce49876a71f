// OUT slot cases
