# A final database cut down to the lower 80% of its rows, which check-outline must refuse

set database [odb::dbDatabase_create]
odb::read_db $database $::env(FINAL_DB)
set block [[$database getChip] getBlock]
set core [$block getCoreArea]
set cut [expr {[$core yMin] + 0.8 * [$core dy]}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
    }
}
$block setCoreArea [$block computeCoreArea]
odb::write_db $database $::env(WRONG_DB)
