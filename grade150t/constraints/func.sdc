source grade150/constraints/func.sdc
source grade150t/constraints/trim.sdc
