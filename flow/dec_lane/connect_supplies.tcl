# buffers added by repair during placement come without supply connections
global_connect
