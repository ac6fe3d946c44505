# Bad input for scripts/check_supply_deck.py: the supply deck with every current sink 2% larger.
/^I/ { $NF = sprintf("%.4e", 1.02 * $NF); scaled++ }
{ print }
END { if (!scaled) { print "scaled_sinks.awk: no current sink in the deck" > "/dev/stderr"; exit 1 } }
