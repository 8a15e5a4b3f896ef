# Register arrays are mapped to one register per word before synthesis. The
# memory passes of synth would merge the constant-index ports of the peak
# stage lists into wide rows (list_k into two 32-bit words), and the
# registers would then be named after rows that the RTL does not have.
memory_collect
memory_map
