# Liberty view of one corner

# Add the partitions' typical views to the top's typical corner. The top's configuration reads them
# at the slow and fast corners alone, and without them the top's typical view would lose every
# arc that passes through a partition.
foreach file $::env(VIEWS_TYP_LIBS) {
  if { [lsearch -exact $::env(TYP_LIB_FILES) $file] < 0 } {
    append ::env(TYP_LIB_FILES) " $file"
  }
}

source $::env(FLOW_SCRIPTS)/abstract.tcl
