set core_period 6.666
set axi_clock_divided 1
set scan_en_value 0
set test_mode_value 0
source constraints/sar_checker.sdc
source constraints/ports.sdc
