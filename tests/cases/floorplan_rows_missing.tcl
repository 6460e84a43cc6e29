# expect: outline
# only: vxu_c
# The 20 topmost core rows taken out, so that the core is lower than the configuration's
set rows [lsort -integer -decreasing -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]]
foreach item [lrange $rows 0 19] {
  odb::dbRow_destroy [lindex $item 0]
}
