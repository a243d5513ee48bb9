# scan shift runs at 25 MHz in every part, with the same constraints
source constraints/shift.sdc
