#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stage key when its inputs' content changes
# ============================================================================

# Key file, then the stage's inputs; STAMP_SETTINGS adds its settings
key=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$key")"
new=$( { printf '%s\n' "$STAMP_SETTINGS"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1 )

# Keep the old file and its date when nothing changed, so make skips the stage
if [ -f "$key" ] && [ "$(cat "$key")" = "$new" ]; then
    exit 0
fi
printf '%s\n' "$new" > "$key"
