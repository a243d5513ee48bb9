source grade150/constraints/shift.sdc
source grade150t/constraints/trim.sdc
