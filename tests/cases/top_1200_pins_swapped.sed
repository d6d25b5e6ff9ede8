# Release 1.3's top with c_ready and c_valid swapped: the 1.2 GHz trial's
# floorplan must refuse it as a pin reference.
/^    - c_ready /,/;$/ s/FIXED ( 186252 /FIXED ( 186348 /
/^    - c_valid /,/;$/ s/FIXED ( 186348 /FIXED ( 186252 /
