# Bad input for scripts/scan_flush.sh: the chain list with chain 7 one flop longer than stitched.
BEGIN { FS = OFS = "\t" }
$1 == "7" { $3 = $3 + 1 }
{ print }
