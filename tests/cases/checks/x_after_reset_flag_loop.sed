# ============================================================================
# x_after_reset_flag_loop.sed
# Fault: the flag's spare flop takes its own output as D
# ============================================================================

# FLAG_FLOP stands for the flop's instance, which the rejects target fills in from the table
# of used spares. With D on its own QN the flop keeps its unknown start for ever.
/^ *SDFHx1_ASAP7_75t_[A-Z]* FLAG_FLOP (/{
  :join
  /;/!{
    N
    b join
  }
  s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/
  s/\.D([^)]*)\(.*\)\.QN(\([^)]*\))/.D(\2)\1.QN(\2)/
}
