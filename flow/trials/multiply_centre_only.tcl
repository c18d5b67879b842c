# Floorplan trial C: the multiply array between both bank columns, every other unit where global
# placement puts it
# Trial B's Lehmer region drew the Lehmer unit's traffic with the stream control across the east bank
# column; here only the array is held, so the placer may keep the Lehmer unit beside its partners.
set unit_regions {
  multiply centre centre {u_multiply}
}
