# First line of a hand-off view: its generator, in place of the writer's stamp

proc stamp_view { path line } {
  set source [open $path]
  set text [read $source]
  close $source
  if { [regexp {^[^\n]*generated-by[^\n]*\n} $text first] } {
    set text [string range $text [string length $first] end]
  }
  set sink [open $path w]
  puts -nonewline $sink "$line\n$text"
  close $sink
}
