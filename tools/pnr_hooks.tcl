# CLOCK TREE

# The tree builder spends skew on timing unless a limit bounds it.
proc hook_cts_options {} {
  return [list -max_skew $::cts(max_skew)]
}
