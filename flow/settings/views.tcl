# The hand-off parasitics use the kit's extraction rules and the technology
# LEF's via resistances, as sign-off does, and each corner scales capacitance
# to its max or min RC as sign-off's parasitics do.
set view_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set view_capacitance_scale {slow 1.12 typ 1.00 fast 0.88}
