# Port buffers and repair buffers join the supply nets by the grid's connection rules.
global_connect
