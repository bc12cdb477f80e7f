# ============================================================================
# cell_counts.awk : cell classes from a gatesyn cell usage report
# ============================================================================

# Cell lines read "count area cell". Only the first module table counts.
/^ *Chip area/ { done = 1 }

!done && NF == 3 && $1 ~ /^[0-9]+$/ && $3 ~ /_ASAP7_|^fake|^mklu_/ {
  count = $1
  cell = $3
  total += count
  if (cell ~ /^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)/) sequential += count
  if (cell ~ /^(BUF|HB[0-9]|CKBUF)/) buffers += count
  if (cell ~ /^INV|^CKINV/) inverters += count
  if (cell ~ /^fake|^mklu_/) macros += count
  if (cell ~ /_ASAP7_75t_SL$/) slvt += count
  if (cell ~ /_ASAP7_75t_L$/) lvt += count
  if (cell ~ /_ASAP7_75t_R$/) rvt += count
}

END {
  logic = total - macros
  printf "%-12s %8d\n", "cells", total
  printf "%-12s %8d\n", "sequential", sequential
  printf "%-12s %8d\n", "buffers", buffers
  printf "%-12s %8d\n", "inverters", inverters
  printf "%-12s %8d\n", "macros", macros
  printf "%-12s %8d\n", "lvt", lvt
  printf "%-12s %8d\n", "rvt", rvt
  printf "%-12s %8d\n", "slvt", slvt
  printf "%-12s %8.1f\n", "slvt_pct", logic ? 100.0 * slvt / logic : 0
}
