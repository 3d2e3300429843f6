# Port and repair buffers arrive without supply connections, and the flow connects
# them only in its final report.
global_connect
