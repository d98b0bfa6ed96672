# tsdf_top, functional mode as the flow times it (ps, fF)
source constraints/tsdf_top.func.sdc

# Gated scan outputs
# The flow frees scan_en after reading this file (release_scan_enable in
# flow/setup.tcl), so that repair buffers the enable's tree and the shift
# paths see hold repair. It would then time the paths into scan_out as if
# scan_en could be high at 1 GHz (placement read -131.6 ps on them) and
# repair paths that never carry data in this mode. Every chain leaves
# through an AND with scan_en at its scan_out port, traced by the
# floorplan check, so with scan_en low the ports are constant and no path
# reaches them. Sign-off and flat timing hold scan_en at 0 and read the
# functional SDC alone, and the shift mode times these paths at 100 MHz.
set_false_path -setup -to [get_ports {scan_out[*]}]
