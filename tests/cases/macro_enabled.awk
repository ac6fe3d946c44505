# Bad input for scripts/scan_flush.sh: the netlist with the first lattice macro's chip enable
# tied high, as if it were not held off during shift.
$1 == "fakeram_256x128" && !done { inside = 1 }
inside && /\.ce_in\(/ {
  sub(/\.ce_in\([^)]*\)/, ".ce_in(1'b1)")
  inside = 0
  done = 1
}
{ print }
END { if (!done) { print "macro_enabled.awk: no macro chip enable found" > "/dev/stderr"; exit 1 } }
