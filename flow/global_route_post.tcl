# Diodes go in with a 30% margin on the antenna ratio, so that nets near the limit also pass the
# sign-off check.
repair_antennas -ratio_margin 30
