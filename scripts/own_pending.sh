# Verdict of one of our own simulations against signoff/pending, where its open item is own.NAME.
# A listed item is reported and not counted, and a listed item that passes fails, so that the row is removed.
own_verdict() {
  local name=$1 ok=$2 detail=$3 listed=0
  if grep -Eq "^own\.$name([[:space:]]|$)" signoff/pending 2>/dev/null; then
    listed=1
  fi
  if [ "$ok" = 1 ] && [ $listed = 0 ]; then
    echo "PASS $name: $detail"
  elif [ "$ok" = 1 ]; then
    echo "FAIL $name: passes but is still listed in signoff/pending: $detail"
    return 1
  elif [ $listed = 1 ]; then
    echo "OPEN $name: $detail"
  else
    echo "FAIL $name: $detail"
    return 1
  fi
}
