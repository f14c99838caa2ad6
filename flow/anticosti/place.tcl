# supplies of the buffers that timing repair added after the power grid
global_connect
