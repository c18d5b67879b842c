# Floorplan trial B: the multiply array between both bank columns, the Lehmer unit in the east band
# The array reads both columns' banks through the bank registers and writes its sums back, so in the
# centre no read bus of a west bank crosses the east column. The Lehmer unit writes the cofactor
# SRAM in the south-east corner, so it takes the east band, against the east bank column.
set unit_regions {
  multiply centre centre {u_multiply}
  lehmer   east   west   {u_lehmer}
}
