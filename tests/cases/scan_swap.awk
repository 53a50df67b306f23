# the flops at POSITION and POSITION + 1 of CHAIN change places, and the position column stays in order
$1 == chain && $2 == position {
  held = $3 " " $4
  next
}
$1 == chain && $2 == position + 1 && held != "" {
  print $1, position, $3, $4 > output
  print $1, $2, held > output
  swapped = 1
  next
}
{
  print > output
}
END {
  if (!swapped) {
    print "no flops at positions " position " and " position + 1 " of chain " chain
    exit 1
  }
}
