#!/usr/bin/env bash
# Full sign-off build

set -u
cd "$(dirname "$0")/.."

# Run every stage that is not up to date, side by side within the machine's share
# Arguments go to scripts/stage.py, such as the stages to end with, or --rerun NAME.
exec python3 scripts/stage.py run scripts/signoff_stages.toml --cores "${SIGNOFF_CORES:-15}" \
  --memory "${SIGNOFF_MEMORY_GB:-48}" "$@"
