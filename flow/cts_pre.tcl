# the trunk runs on M5 and above, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5
