# scales every capacitance of a SPEF (net totals and the *CAP sections) by scale
$1 == "*D_NET" {
  $3 = $3 * scale
  section = ""
}
$1 == "*CONN" || $1 == "*RES" || $1 == "*END" {
  section = ""
}
section == "cap" && NF >= 3 {
  $NF = $NF * scale
}
$1 == "*CAP" {
  section = "cap"
}
{ print > output }
