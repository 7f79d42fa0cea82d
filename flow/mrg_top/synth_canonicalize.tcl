# The slices are hardened blocks, so their instances in the top's netlist
# take no parameters.
foreach parameter {DUP_DEPTH lane node} {
  setparam -unset $parameter t:mrg_slice
}
