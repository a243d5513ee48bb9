source grade150/constraints/bist.sdc
source grade150t/constraints/trim.sdc
