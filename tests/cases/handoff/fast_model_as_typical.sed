# ============================================================================
# fast_model_as_typical.sed
# Fault: a FF model relabelled with the TT conditions
# ============================================================================

s/^\(  nom_temperature : \)0\.0;/\125.0;/
s/^\(  nom_voltage : \)0\.77;/\10.70;/
s/^\(  voltage_map("VDD", \)0\.77);/\10.70);/
