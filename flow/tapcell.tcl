# The kit has no tap or end cells. Rows are cut under each SRAM and its halo.
cut_rows
