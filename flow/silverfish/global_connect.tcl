# Buffers added by repair after the power grid join the supply nets here.
global_connect
