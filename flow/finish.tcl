error "the finishing stage (metal fill, hand-off views and the GDS merge) is not written yet"
