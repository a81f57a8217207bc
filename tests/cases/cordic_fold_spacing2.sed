# ===========================================================================
# cordic_fold_spacing2.sed : CORDIC bench issuing points two cycles apart
# ===========================================================================
s/localparam int SPACING = 3;/localparam int SPACING = 2;/
