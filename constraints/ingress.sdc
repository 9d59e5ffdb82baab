# ============================================================================
# ingress.sdc
# Ingress partition constraints by clock and interface
# ============================================================================

source constraints/partition.sdc

# ----------------------------------------------------------------------------
# Interface: ACE-Lite slave, from the top's south slices
# ----------------------------------------------------------------------------

set ace_in [get_ports {s_awvalid s_awid* s_awaddr* s_awlen* s_awsize* s_awburst* s_awlock s_awcache* s_awprot* s_awqos* s_awregion* s_awsnoop* s_awdomain* s_awbar* s_wvalid s_wdata* s_wstrb* s_wlast s_bready}]
set_input_delay  {*}$outside -max $input_max $ace_in
set_input_delay  {*}$outside -min 0 $ace_in

set ace_out [get_ports {s_awready s_wready s_bvalid s_bid* s_bresp*}]
set_output_delay {*}$outside -max $output_max $ace_out
set_output_delay {*}$outside -min 0 $ace_out

# ----------------------------------------------------------------------------
# Interface: snoop AC and CR, to and from the top's north slices
# ----------------------------------------------------------------------------

set snoop_in [get_ports {snp0_acready snp0_crvalid snp0_crresp* snp1_acready snp1_crvalid snp1_crresp*}]
set_input_delay  {*}$outside -max $input_max $snoop_in
set_input_delay  {*}$outside -min 0 $snoop_in

set snoop_out [get_ports {snp0_acvalid snp0_acaddr* snp0_acsnoop* snp0_acprot* snp0_crready snp1_acvalid snp1_acaddr* snp1_acsnoop* snp1_acprot* snp1_crready}]
set_output_delay {*}$outside -max $output_max $snoop_out
set_output_delay {*}$outside -min 0 $snoop_out

# ----------------------------------------------------------------------------
# Interface: allocation, write data and snoop status to the banks
# ----------------------------------------------------------------------------

set to_banks [get_ports {alloc_* wd_valid* wd_entry* wd_row* wd_data* wd_strb* snp_valid* snp_entry* snp_dirty* snp_error*}]
set_output_delay {*}$outside -max $output_max $to_banks
set_output_delay {*}$outside -min 0 $to_banks

# ----------------------------------------------------------------------------
# Interface: credits, freed lines and completions from the banks
# ----------------------------------------------------------------------------

set from_banks [get_ports {wd_credit* free_valid* free_entry* done_valid* done_wnum* done_resp*}]
set_input_delay  {*}$outside -max $input_max $from_banks
set_input_delay  {*}$outside -min 0 $from_banks

# ----------------------------------------------------------------------------
# Interface: snoop data tags to the top's router
# ----------------------------------------------------------------------------

set tags_out [get_ports {sdt0_* sdt1_*}]
set_output_delay {*}$outside -max $output_max $tags_out
set_output_delay {*}$outside -min 0 $tags_out

# ----------------------------------------------------------------------------
# Interface: configuration and status from the top's register file
# ----------------------------------------------------------------------------

set cfg_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_wstrb* cfg_snoop_en* cfg_drain}]
set_input_delay  {*}$outside -max $input_max $cfg_in
set_input_delay  {*}$outside -min 0 $cfg_in

set cfg_out [get_ports {cfg_ack cfg_rdata* cfg_err cfg_idle cfg_port_idle*}]
set_output_delay {*}$outside -max $output_max $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out
