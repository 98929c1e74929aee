# fails: macro halos
# A row is added across the whole core at the height of the first receive buffer macro, as if the rows had
# been made without cutting them around the macros.
read_db $env(INPUT)
set block [ord::get_db_block]
set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}] 0]
set template [lindex [$block getRows] 0]
set site [$template getSite]
set core [$block getCoreArea]
set sites [expr {[$core dx] / [$site getWidth]}]
odb::dbRow_create $block case_row $site [$core xMin] [[$macro getBBox] yMin] R0 HORIZONTAL $sites [$site getWidth]
write_db $env(CASE_DIR)/design.odb
