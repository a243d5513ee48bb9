source grade150/constraints/shift.sdc
source eco/beam_trim/constraints/trim.sdc
