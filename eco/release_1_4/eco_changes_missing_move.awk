# Drops the first load move of the lost counter, so that one register of
# that counter keeps its old input.
/^# lost$/ { lost = 1 }
lost && !done && /^move / { done = 1; next }
{ print }
