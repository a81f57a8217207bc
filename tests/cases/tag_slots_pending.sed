# ===========================================================================
# tag_slots_pending.sed : miss allocating a slot whose fill is in flight
# ===========================================================================
s/assign allocate = lookup_active & !hit & selected_idle & !selected_pending & request_room;/assign allocate = lookup_active \& !hit \& selected_idle \& request_room;/
