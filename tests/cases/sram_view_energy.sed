# ============================================================================
# sram_view_energy.sed  Kit clock energy on both edges
# ============================================================================
/rise_power(scalar)/,/}/s/values (.*)/values ("1.345")/
/fall_power(scalar)/,/}/s/values (.*)/values ("1.345")/
