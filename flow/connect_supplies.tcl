# Supply pins of the buffers that repair has just added
global_connect
