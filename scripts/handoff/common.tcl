# Procedures shared by the hand-off sessions

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $path.tmp $path
}

# The kit's R and L cells of one corner and any other Liberty files, in OpenSTA
proc read_libraries {corner args} {
  suppress_msg 1212
  foreach lib [corner_libs [string toupper $corner] {R L}] {
    read_liberty $lib
  }
  foreach lib $args {
    read_liberty $lib
  }
}
