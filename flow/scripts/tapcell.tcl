# Rows around the SRAMs

# Cut the rows under each SRAM and 10 um around it, so that no cell stands in
# the access area of the pin edge. The kit has no tap or end cap cells to add.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20
