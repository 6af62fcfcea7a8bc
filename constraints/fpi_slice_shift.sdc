# Scan shift at 100 MHz, with test_mode held high and scan_en timed as data
set ::sdc_mode shift
source [file join [file dirname [info script]] fpi_slice.sdc]
