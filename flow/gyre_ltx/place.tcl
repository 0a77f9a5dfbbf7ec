# ============================================================================
# place.tcl  Gyre-LTX port buffers ahead of global placement
# ============================================================================

# Every port gets a buffer of its own, placed beside its pin. The link and
# reverse channel ports would otherwise run straight into the partitions.
buffer_ports -inputs -outputs
