# Antennas are repaired here with jumpers only. Diodes wait for the repair after detailed
# routing: in run r05 the diodes of the stock repair at this stage could not all be legalized
# (DPL-0036), which stopped the step.
repair_antennas -iterations 5 -jumper_only
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
