# Bad input for scripts/check_view_lef.py: the LEF view with the shapes of one pin moved 0.2 um
# up, so the pin still lies on the die edge but outside its box in the routed DEF.
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.2); $5 = sprintf("%.3f", $5 + 0.2); moved = 1 }
inside && $1 == "END" && $2 == pin { inside = 0 }
{ print }
END { if (!moved) { print "shifted_pin.awk: no shape of pin " pin " in the LEF" > "/dev/stderr"; exit 1 } }
