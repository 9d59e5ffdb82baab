# ============================================================================
# iocb_top_remove.txt
# Hold buffers taken out in the top's routed ECO
# ============================================================================

# The hold repair put five buffers between snp1_cdlast and the snoop tag
# logic of port 1, and sign-off's setup at SS missed by 2.2 ps at
# u_north.u_router.u_tags1.cd_open, where hold through them kept 90 ps at FF
# and 210 ps at SS. The last two of the chain are taken out.
# buffer
hold20806
hold20807
