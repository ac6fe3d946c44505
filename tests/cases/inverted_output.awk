# Bad input for the routed equivalence check: the netlist with the cell that drives
# vid_out_tvalid turned from an inverter into a buffer or back, so the output is inverted.
/^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / { inside = 1; held = "" }
inside {
  held = held $0 "\n"
  if ($0 ~ /;/) {
    if (held ~ /\.Y\(vid_out_tvalid\)/) {
      if (held ~ /^ *INV/) changed = sub(/^ *INV[A-Za-z0-9]*_ASAP7_75t_/, " BUFx2_ASAP7_75t_", held)
      else changed = sub(/^ *BUF[A-Za-z0-9]*_ASAP7_75t_/, " INVx2_ASAP7_75t_", held)
    }
    printf "%s", held
    inside = 0
  }
  next
}
{ print }
END { if (!changed) { print "inverted_output.awk: no buffer or inverter drives vid_out_tvalid" > "/dev/stderr"; exit 1 } }
