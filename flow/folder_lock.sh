# Folder lock of a flow stage
# The lock is inherited by the tools that the stage starts, so it is held until they end even if
# the stage's script is killed first.
lock_folder() {
  exec 9> "$2/.lock"
  if ! flock -n 9; then
    echo "$1: $2 is in use by another run, refused" >&2
    exit 1
  fi
}
