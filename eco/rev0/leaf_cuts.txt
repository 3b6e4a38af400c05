# Register pins of route-20 whose loads in the changed cones take the mended decode's input. The
# classifier columns' pad decode and the chroma unit's boundary decode are unchanged in form: they
# read the boundary rows as -4 and as -2 and -1 with the first- and last-segment terms off.
# register pin (QN of the scan flop)                              source in the revision
u_back.u_luma.g_column[0].u_column.u_gradients.down_along[8]/QN  ~u_back.u_luma.g_column[0].u_column.u_gradients.boundary_along[8]
u_back.u_luma.g_column[0].u_column.u_gradients.down_along[7]/QN  ~u_back.u_luma.g_column[0].u_column.u_gradients.boundary_along[7]
u_back.u_luma.g_column[0].u_column.first_copy[0]/QN  1
u_back.u_luma.g_column[0].u_column.first_copy[1]/QN  1
u_back.u_luma.g_column[1].u_column.u_gradients.down_along[8]/QN  ~u_back.u_luma.g_column[1].u_column.u_gradients.boundary_along[8]
u_back.u_luma.g_column[1].u_column.u_gradients.down_along[7]/QN  ~u_back.u_luma.g_column[1].u_column.u_gradients.boundary_along[7]
u_back.u_luma.g_column[1].u_column.first_copy[0]/QN  1
u_back.u_luma.g_column[1].u_column.first_copy[1]/QN  1
u_back.u_luma.g_column[2].u_column.u_gradients.down_along[8]/QN  ~u_back.u_luma.g_column[2].u_column.u_gradients.boundary_along[8]
u_back.u_luma.g_column[2].u_column.u_gradients.down_along[7]/QN  ~u_back.u_luma.g_column[2].u_column.u_gradients.boundary_along[7]
u_back.u_luma.g_column[2].u_column.first_copy[0]/QN  1
u_back.u_luma.g_column[2].u_column.first_copy[1]/QN  1
u_back.u_luma.g_column[3].u_column.u_gradients.down_along[8]/QN  ~u_back.u_luma.g_column[3].u_column.u_gradients.boundary_along[8]
u_back.u_luma.g_column[3].u_column.u_gradients.down_along[7]/QN  ~u_back.u_luma.g_column[3].u_column.u_gradients.boundary_along[7]
u_back.u_luma.g_column[3].u_column.first_copy[0]/QN  1
u_back.u_luma.g_column[3].u_column.first_copy[1]/QN  1
u_back.u_chroma.row[7]/QN  ~u_back.u_chroma.boundary_row[7]
u_back.u_chroma.row[6]/QN  ~u_back.u_chroma.boundary_row[6]
u_back.u_chroma.first_seg/QN  1
u_back.u_chroma.last_seg/QN  1
