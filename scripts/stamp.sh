#!/bin/bash
# Stage input stamp
# STAMP is rewritten only when the hashes of the FILEs change, so make redoes a
# stage for new content and never for a new date alone.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
temporary=$stamp.$$
trap 'rm -f "$temporary"' EXIT

# Hash every input; a missing input stops the build
sha256sum -- "$@" > "$temporary"

# Replace the stamp only when the hashes differ
if cmp -s "$temporary" "$stamp"; then
    exit 0
fi
mv "$temporary" "$stamp"
echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
