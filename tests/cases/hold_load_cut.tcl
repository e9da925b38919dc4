read_db $::env(CASE_IN)
set block [ord::get_db_block]

# the single load of the first hold cell that ends a chain, taken off its net
set cut ""
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$block getInsts]] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] == 1 && [llength [$net getBTerms]] == 0 &&
       ![string match hold* [[[lindex $loads 0] getInst] getName]] } {
    set cut [lindex $loads 0]
  }
  if { $cut ne "" } {
    break
  }
}
if { $cut eq "" } {
  puts "no hold cell drives a cell other than a hold cell"
  exit 1
}
puts "cut [$inst getName] from [string map { \\ "" } [[$cut getInst] getName]]/[[$cut getMTerm] getName]"
$cut disconnect
write_db $::env(CASE_OUT)
