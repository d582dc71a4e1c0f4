#!/bin/bash
# Copy of a netlist without one output port of its top
set -euo pipefail
port=$1 source=$2 target=$3

# Drop the name from the header's list and turn its declaration into a wire.
PORT="$port" perl -0pe '
    my $port = $ENV{PORT};
    s{^(module\s+\S+\s*\()([^;]*?)(\)\s*;)}{
        my ($head, $list, $tail) = ($1, $2, $3);
        my @kept = grep { $_ !~ /^\s*\Q$port\E\s*$/ } split /,/, $list;
        die "equiv: no port $port in the header\n" if @kept == scalar(split /,/, $list);
        $head . join(",", @kept) . $tail
    }me or die "equiv: no module header\n";
    s{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\Q$port\E\s*;)}{$1wire$2}m or die "equiv: no output $port\n";
' "$source" > "$target"
