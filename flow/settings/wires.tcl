# Timing after routing reads the platform's extraction rules. A part that
# sets this to 1 reads wires as sign-off extracts them instead (the kit's
# rules, the technology LEF's via resistances and each corner's capacitance
# scale), so that the flow's slack and slew are sign-off's.
set signoff_wires 0
