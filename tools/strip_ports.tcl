lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source r]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+\\\\?$top\\s*\\(\[^;\]*\\);" $text header]} {
    error "module $top not found in $source"
}
lassign $header first last
set head [string range $text $first $last]
foreach port $ports {
    set before $head
    regsub "\\s*,\\s*$port\\M" $head "" head
    if {$head eq $before} {
        regsub "\\m$port\\s*,\\s*" $head "" head
    }
    if {$head eq $before} {
        error "port $port not in the header of $top"
    }
}
set body [string range $text [expr {$last + 1}] end]
foreach port $ports {
    if {![regsub "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $body "wire\\1$port;" body]} {
        error "no output declaration of $port in $top"
    }
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {$first - 1}]]$head$body"
close $channel
