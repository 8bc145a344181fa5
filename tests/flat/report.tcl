set misses 0
proc figure {name value} { puts "FIGURE $name $value" }
proc held {ok text} {
    if {$ok} {
        puts "ok:   $text"
    } else {
        puts "MISS: $text"
        incr ::misses
    }
}
proc verdict {name} {
    if {$::misses > 0} {
        puts "[string toupper $name] FAILED: $::misses misses"
        exit 1
    }
    puts "[string toupper $name] PASSED"
    exit 0
}
proc stop {text} {
    held 0 $text
    verdict $::check
}
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
