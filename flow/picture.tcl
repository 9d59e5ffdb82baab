# ============================================================================
# picture.tcl
# Layout picture from a stage's DEF
# ============================================================================

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {$level eq "iocb_top"} {
  foreach block {merge_bank ingress} { read_lef $::env(BLOCK_VIEWS)/$block.lef }
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible false
foreach layer {M4 M5 M6} { gui::set_display_controls "Layers/$layer" visible true }
save_image [file normalize $::env(IMAGE)]
