# Window copy of a Verilator SAIF: lead time off the low time, slashed names dropped
skip {
  depth += gsub(/\(/, "(") - gsub(/\)/, ")")
  if (depth <= 0) skip = 0
  next
}
/^ *\(INSTANCE [^ ]*\// {
  skip = 1
  depth = gsub(/\(/, "(") - gsub(/\)/, ")")
  next
}
/^\(DURATION / { print "(DURATION " span ")"; next }
/^ *\([^ ]*\/[^ ]* \(T0/ { next }
{
  if (match($0, /\(T0 [0-9]+\)/)) {
    value = substr($0, RSTART + 4, RLENGTH - 5) - from
    $0 = substr($0, 1, RSTART - 1) "(T0 " value ")" substr($0, RSTART + RLENGTH)
  }
  print
}
