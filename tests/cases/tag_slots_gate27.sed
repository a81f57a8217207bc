# ===========================================================================
# tag_slots_gate27.sed : tag register of slot 27 never loaded
# ===========================================================================
# The clock gate of slot 27's tag opens only in reset, as in the surviving
# mutant of lens 0's tag stage.
s/\.enable      (claim),/.enable      ((i == 27) ? 1'b0 : claim),/
