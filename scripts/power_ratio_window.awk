# Window copy of a Verilator SAIF: lead time off the low time, slashed instance names nested.
# The blocks that synthesis keeps whole (the memory BIST units) reach the flat netlist as names
# such as u_core.u_bist_tdi0/_108_, which Verilator writes as one SAIF name; OpenSTA's SAIF reader
# takes a slash only between names, and the database holds these cells one level down, under the
# block's instance. Each such INSTANCE is written as nested INSTANCEs. Run 27's check had dropped
# them instead and left 8,592 of 141,945 pins unannotated; with the nesting the pins left are
# those of cells that the simulated netlist leaves out (antenna diodes, bond pads). Slashed names
# in a NET list are nets of the top level, which annotate no pin, and are dropped.
track {
  depth += gsub(/\(/, "(") - gsub(/\)/, ")")
  if (depth <= 0) {
    track = 0
    for (i = 0; i < extra; i++) $0 = $0 ")"
  }
}
!track && /^ *\(INSTANCE [^ ]*\// {
  match($0, /\(INSTANCE [^ ]*/)
  name = substr($0, RSTART + 10, RLENGTH - 10)
  extra = gsub(/\//, " (INSTANCE ", name)
  $0 = substr($0, 1, RSTART + 9) name substr($0, RSTART + RLENGTH)
  track = 1
  depth = gsub(/\(/, "(") - gsub(/\)/, ")") - extra
  if (depth <= 0) {
    track = 0
    for (i = 0; i < extra; i++) $0 = $0 ")"
  }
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
