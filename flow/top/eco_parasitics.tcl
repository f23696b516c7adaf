source flow/top/design.tcl
source flow/common/parasitics.tcl

# PARASITICS OF THE ROUTED TOP
# Extracted in a session of its own, which writes no database: extraction drops the
# router's patches from the one it reads.
write_corner_spef $env(PARASITICS) {slow fast}
