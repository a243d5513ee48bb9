# The macro clock buffers and their nets are kept from later repairs, which
# judge a clock net only by its slew. In run r24 the electrical repair split
# the one net that crosses both residue rows, sized its buffer down and left
# an SRAM's clock 0.36 ns behind its read registers.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}
