# Buffers and resized cells come without supply connections. Join them by the grid's rules.
global_connect
