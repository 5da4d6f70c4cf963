# net names apart from instance names
# The clock-tree hook names each tree cell's output net after the cell. Verilog keeps nets and
# instances in one name space, so a reader of the final netlist stops on them (run r05). Such a
# net takes the suffix _net before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
utl::info FLW 950 "nets renamed apart from instances: $renamed"
