source grade150/constraints/bist.sdc
source eco/beam_trim/constraints/trim.sdc
