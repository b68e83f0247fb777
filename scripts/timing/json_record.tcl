# JSON records for the timing scripts

# Quote a string, escaping what JSON asks for
proc json_string {text} {
  set text [string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]
  return "\"$text\""
}

# Values must already be JSON: numbers, or the result of these procs
proc json_object {args} {
  set members {}
  foreach {key value} $args {
    lappend members "[json_string $key]: $value"
  }
  return "\{[join $members {, }]\}"
}

proc json_array {args} {
  return "\[[join $args {, }]\]"
}
