#!/bin/sh
# first and release runs of every configuration from one queue, at most JOBS side by side
# A configuration's release run waits until its first run has ended, since its record check reads the figures
# that the first run writes. Each run keeps its own folder and log.
# Each run is given CORES cores (its -j), so that JOBS runs side by side never ask for more than the machine has.
# A configuration named in SIGNOFF_ALONE (a list in the environment) has its first and then its release run after
# the queue has ended, with no other run beside them.
# usage: signoff_runs.sh SIGNOFF JOBS CORES "FIRST_FLAGS" FIRST_DIR RELEASE_DIR CONFIG...

# one run of the queue
if [ "$1" = "--job" ]; then
    kind=$2
    config=$3
    case "$kind:$config" in
        first:?*|release:?*) ;;
        *) echo "signoff_runs.sh: a job is 'first CONFIG' or 'release CONFIG', not '$kind $config'" >&2; exit 2 ;;
    esac
    if [ "$kind" = first ]; then
        $SIGNOFF_COMMAND run "signoff/$config.toml" -j "$CORES" $FIRST_FLAGS --out "$FIRST_DIR/$config" \
            > "$FIRST_DIR/$config.log" 2>&1
        status=$?
        touch "$FIRST_DIR/$config.ended"
    else
        while [ ! -f "$FIRST_DIR/$config.ended" ]; do
            sleep 10
        done
        $SIGNOFF_COMMAND run "signoff/$config.toml" -j "$CORES" --release --out "$RELEASE_DIR/$config" \
            > "$RELEASE_DIR/$config.log" 2>&1
        status=$?
    fi
    echo "$kind run of $config ended at $(date +%H:%M:%S) with exit $status"
    exit $status
fi

SIGNOFF_COMMAND=$1
jobs=$2
CORES=$3
FIRST_FLAGS=$4
FIRST_DIR=$5
RELEASE_DIR=$6
shift 6
case "$jobs$CORES" in
    ''|*[!0-9]*) echo "signoff_runs.sh: JOBS and CORES must be whole numbers, not '$jobs' and '$CORES'" >&2; exit 2 ;;
esac
export SIGNOFF_COMMAND CORES FIRST_FLAGS FIRST_DIR RELEASE_DIR

mkdir -p "$FIRST_DIR" "$RELEASE_DIR"
for config in "$@"; do
    rm -f "$FIRST_DIR/$config.ended"
done

queued=
alone=
for config in "$@"; do
    case " $SIGNOFF_ALONE " in
        *" $config "*) alone="$alone $config" ;;
        *) queued="$queued $config" ;;
    esac
done
for config in $SIGNOFF_ALONE; do
    case " $* " in
        *" $config "*) ;;
        *) echo "signoff_runs.sh: $config in SIGNOFF_ALONE is not among the configurations" >&2; exit 2 ;;
    esac
done

# every first run ahead of every release run
status=0
{
    for config in $queued; do
        echo "first $config"
    done
    for config in $queued; do
        echo "release $config"
    done
} | xargs -r -P "$jobs" -L 1 "$0" --job || status=1

for config in $alone; do
    "$0" --job first "$config" || status=1
    "$0" --job release "$config" || status=1
done

for config in "$@"; do
    echo "$config: $(tail -1 "$FIRST_DIR/$config.log")"
done
for config in "$@"; do
    echo "$config, release: $(tail -1 "$RELEASE_DIR/$config.log")"
done
exit $status
