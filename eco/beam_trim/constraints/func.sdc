source grade150/constraints/func.sdc
source eco/beam_trim/constraints/trim.sdc
