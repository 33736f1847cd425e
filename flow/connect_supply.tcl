# Buffers added by repair take their supply from the global connection rules, which only the final stage applies.
global_connect
