# ============================================================================
# scan.tcl : swap plain flops for scan flops
# ============================================================================
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/tpe_top/config.tcl
set_thread_count $thread_count

open_stage power

# Every plain flop becomes a scan flop, with its SE on the scan enable port
swap_scan_flops [ord::get_db_block] $scan_enable_port

check_kept_cells [ord::get_db_block] $revision_cells
save_stage scan
