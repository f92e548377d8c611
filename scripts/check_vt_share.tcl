set slvt_limit 32.0

proc fail {message} {
  puts "vt share: FAIL, $message"
  exit 1
}

if {![info exists ::env(VT_DB)] || ![file exists $::env(VT_DB)]} {
  fail "no database (VT_DB=X.odb openroad -exit -no_init [info script])"
}
read_db $::env(VT_DB)

# COUNT BY FLAVOUR
# Macros, and fill, tap and decap cells (LEF class CORE SPACER and WELLTAP),
# are left out: they carry no logic, and counting them would dilute the share.
array set count {R 0 L 0 SL 0 SRAM 0}
set skipped 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock] || [lsearch -exact {CORE_SPACER CORE_WELLTAP ENDCAP} [$master getType]] >= 0} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} { fail "no Vt flavour in cell $name" }
  incr count($flavour)
}

set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} { fail "no standard cells in $::env(VT_DB)" }
set share [expr {100.0 * $count(SL) / $total}]

set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "vt share: RVT %d, LVT %d, SLVT %d, SRAM %d, %d cells, SLVT %.1f%% (limit %.0f%%), %d macros and physical cells left out, %s" \
  $count(R) $count(L) $count(SL) $count(SRAM) $total $share $slvt_limit $skipped $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
