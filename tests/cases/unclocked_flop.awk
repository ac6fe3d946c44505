# Bad input for the routed netlist's equivalence proof: one functional flop with its clock taken
# from a spare island's tie net, so that it never loads again. Run with -v flop=INSTANCE.
index($0, "\\" flop "$") { held = 1; text = "" }
held {
  text = text $0 "\n"
  if ($0 ~ /;/) {
    changed = sub(/\.CLK\([^)]*\)/, ".CLK(spare_000_low0)", text)
    printf "%s", text
    held = 0
  }
  next
}
{ print }
END { if (!changed) { print "unclocked_flop.awk: no flop " flop > "/dev/stderr"; exit 1 } }
