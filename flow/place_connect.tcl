# The port buffers that global placement inserts come without supply connections,
# and the placement gate reads this database before any later stage connects them.
global_connect
