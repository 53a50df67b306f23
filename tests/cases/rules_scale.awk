# Writes a copy of the extraction rules with every capacitance table of one metal level scaled.
# usage: awk -v level=N -v scale=S -v output=FILE -f rules_scale.awk rcx_patterns.rules
# A table is the rows between 'DIST count' and 'END DIST' under a heading 'Metal N CONTEXT';
# a row is spacing, coupling capacitance, fringe capacitance and resistance, and only the two
# capacitances are scaled. The resistance tables (RESOVER) are left alone.
BEGIN {
  if (level == "" || scale == "" || output == "") {
    print "usage: awk -v level=N -v scale=S -v output=FILE -f rules_scale.awk RULES" > "/dev/stderr"
    exit 2
  }
  scaled = 0
}
/^Metal [0-9]+ / {
  heading_level = $2
  heading_context = $3
}
/^DIST count/ {
  print > output
  in_table = (heading_level == level && heading_context !~ /^RES/)
  next
}
/^END DIST/ {
  in_table = 0
}
in_table && NF >= 3 {
  for (field = 2; field <= 3; field++) {
    $field = sprintf("%.6g", $field * scale)
  }
  scaled++
}
{ print > output }
END {
  if (scaled == 0) {
    print "no capacitance table of level " level " found" > "/dev/stderr"
    exit 1
  }
  print "scaled " scaled " rows of level " level " by " scale
}
