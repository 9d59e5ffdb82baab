# ============================================================================
# rules_commit_candidate.sed
# Commit candidate held high in the entry table
# ============================================================================

# Mutant of bank_entry_table.sv line 136: |(valid & ~committed & snoop_in)
# stuck at 1
s/assign commit_candidate = (|(valid & ~committed & snoop_in)) | (|snp_valid_q);/assign commit_candidate = 1'b1 | (|snp_valid_q);/
