# ===========================================================================
# cordic_fold_width.sed : folded vectoring step ignoring the narrowed width
# ===========================================================================
# The third step of each stage reads y sign-extended from the register's
# top bit instead of from the width kept after the second step.
s/assign y_source\[2\] = Y_WIDTH'(\$signed(y_q\[W1-1:0\]));/assign y_source[2] = Y_WIDTH'(y_q);/
