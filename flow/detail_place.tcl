# Buffers from repair_design come without supply connections.
global_connect
