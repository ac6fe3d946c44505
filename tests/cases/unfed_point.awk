# Bad input for scripts/check_supply_deck.py: the supply deck without the voltage sources of its
# first feed point, those on the first source's strap up to a strap width (size, in database
# units) above it.
function place(node, parts) {
  split(node, parts, "_")
  return parts[3] " " parts[4]
}
/^V/ && !first { split(place($2), corner, " "); first = 1 }
/^V/ {
  split(place($2), here, " ")
  if (here[1] == corner[1] && here[2] >= corner[2] && here[2] <= corner[2] + size) { dropped++; next }
}
{ print }
END { if (!dropped) { print "unfed_point.awk: no voltage source in the deck" > "/dev/stderr"; exit 1 } }
