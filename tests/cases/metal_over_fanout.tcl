# A tap on a net already at the fanout limit: _03782_ (update_op != OP_WRITE) drives eight loads,
# so the estimate must refuse a ninth.
eco_connect spare_65_inv_0 A _03782_
