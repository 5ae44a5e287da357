# the flow leaves scan_en free so that the shift paths get hold repair, while
# sign-off holds it constant in both modes (low in func, high in shift). Its
# own transitions only have to settle within a 40 ns shift cycle, so they are
# bounded by that here rather than by the compute period across the die.
set_max_delay 40.0 -from [get_ports scan_en]
