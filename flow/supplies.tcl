# Port and repair buffers added during placement join the supply nets here.
global_connect
