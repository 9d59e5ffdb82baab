# ============================================================================
# merge_bank.sdc
# Merge bank constraints by clock and interface
# ============================================================================

source constraints/partition.sdc

# The register files ship a typical view only, so they take a 10% derate
# in place of the 5% of the standard cells.
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# ----------------------------------------------------------------------------
# Interface: ingress to bank
# ----------------------------------------------------------------------------

set from_ingress [get_ports {alloc_* wd_valid wd_entry* wd_row* wd_data* wd_strb* snp_*}]
set_input_delay  {*}$outside -max $input_max $from_ingress
set_input_delay  {*}$outside -min 0 $from_ingress

# ----------------------------------------------------------------------------
# Interface: bank to ingress
# ----------------------------------------------------------------------------

set to_ingress [get_ports {wd_credit free_* done_up_*}]
set_output_delay {*}$outside -max $output_max $to_ingress
set_output_delay {*}$outside -min 0 $to_ingress

# ----------------------------------------------------------------------------
# Interface: top to bank (snoop data, commit grant, completions)
# ----------------------------------------------------------------------------

set from_top [get_ports {sd_* cm_credit rd_req done_valid done_trk* done_resp*}]
set_input_delay  {*}$outside -max $input_max $from_top
set_input_delay  {*}$outside -min 0 $from_top

# ----------------------------------------------------------------------------
# Interface: bank to top (commit request, read data)
# ----------------------------------------------------------------------------

set to_top [get_ports {cm_valid cm_trk* cm_laddr* cm_cache* cm_prot* cm_qos* cm_region* rd_valid rd_data* rd_strb* rd_last}]
set_output_delay {*}$outside -max $output_max $to_top
set_output_delay {*}$outside -min 0 $to_top
