foreach name {LAYOUT_DB LAYOUT_DEF} {
  if {![info exists ::env($name)]} { error "layout_def: $name is not set" }
}
if {![file readable $::env(LAYOUT_DB)]} { error "layout_def: cannot read $::env(LAYOUT_DB)" }
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
