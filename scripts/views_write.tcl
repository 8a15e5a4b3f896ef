read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)

# ABSTRACT
# Metal fill covers the block on every layer up to TopMetal2, so every layer
# that the block uses is obstructed across the outline rather than shape by
# shape, which would show the fill's room as free tracks.
write_abstract_lef -bloat_occupied_layers $views/solent_prd.lef

# NETLISTS
# Cells without a signal pin (fill and decap) are left out of the netlist for
# timing and simulation. The netlist with supply pins keeps them for LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "Left out of the netlist without supply pins: $physical"
write_verilog -remove_cells $physical $views/solent_prd.v
write_verilog -include_pwr_gnd $views/solent_prd_pg.v
