set plain_flop {^sg13g2_dfrbpq?_[12]$}
set scan_flop sg13g2_sdfrbp_1
set scan_chain_limit 850
set scan_band 60.0
set sync_first_stage {\.meta_q(\[\d+\])?(\$\S*)?$}
