# scan shift runs at 25 MHz in both grades, with the same constraints
source constraints/shift.sdc
