# Floorplan trial A: release 1.2's rule on the smaller core
# The bank columns stand 40% of the core width apart about its centre, and no unit has a region,
# so global placement alone decides where the multiply array and the Lehmer unit go.
set unit_regions {}
