# The first shape of afe_channel[0] one Metal2 track (0.48 um) east
/^  PIN afe_channel\[0\]$/ { inside = 1 }
inside && $1 == "RECT" && !moved { $2 += 0.48; $4 += 0.48; $0 = "        " $0; moved = 1 }
/^  END afe_channel\[0\]$/ { inside = 0 }
{ print }
END { if (!moved) { print "abstract_moved_pin.awk: no shape of afe_channel[0] found" > "/dev/stderr"; exit 1 } }
