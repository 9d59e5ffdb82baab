# ============================================================================
# rules_ram_high_empty_mask.sed
# High line RAM half written without strobes
# ============================================================================

# Mutant of bank_line_ram.sv line 47: |write_bytes[STRB_W-1:HALF_BYTES] stuck
# at 1 in write_high
s/assign write_high = write_valid & (|write_bytes\[STRB_W-1:HALF_BYTES\]);/assign write_high = write_valid \& 1'b1;/
