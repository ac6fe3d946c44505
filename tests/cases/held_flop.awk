# Bad input for scripts/reset_x.sh: the netlist with one flop's D taken from its own QN, a register
# that no reset reaches and that keeps an unknown start. Run with -v flop=INSTANCE.
index($0, "\\" flop "$") { held = 1; text = "" }
held {
  text = text $0 "\n"
  if ($0 ~ /;/) {
    match(text, /\.QN\([^)]*\)/)
    output = substr(text, RSTART + 4, RLENGTH - 5)
    changed = sub(/\.D\([^)]*\)/, ".D(" output ")", text)
    printf "%s", text
    held = 0
  }
  next
}
{ print }
END { if (!changed) { print "held_flop.awk: no flop " flop > "/dev/stderr"; exit 1 } }
