# Slang reads unpacked arrays (pipe_row, rotation_used) as memories. Synthesis would
# merge their ports and widen their words, and the flip-flops would lose the names by
# which the RTL proof pairs them, so each word is mapped to flip-flops here.
memory_collect
memory_map
