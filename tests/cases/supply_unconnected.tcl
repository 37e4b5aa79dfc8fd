# The SRAM array supply left off VDD.
set power_pins {^VDD$ ^VDD!$}
