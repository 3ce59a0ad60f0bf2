# repair buffers added during placement join the supplies here
global_connect
