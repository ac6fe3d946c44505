# Bad input for scripts/check_view_liberty.py: the Liberty view with the clock-to-output delay
# tables of one output pin 2% slower, a few ps on its arcs of about 330 ps.
function scaled(line,    out) {
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", 1.02 * substr(line, RSTART, RLENGTH))
    line = substr(line, RSTART + RLENGTH)
  }
  return out line
}
!inside && index($0, "pin(\"" pin "\")") { inside = 1; depth = 0 }
inside && table && /}/ { table = 0 }
inside && table { $0 = scaled($0); changed = 1 }
inside && /cell_(rise|fall)\(/ { table = 1 }
inside { depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth <= 0) inside = 0 }
{ print }
END { if (!changed) { print "scaled_arc.awk: no delay table of pin " pin " in the Liberty view" > "/dev/stderr"; exit 1 } }
