$1 == "ROW" && $5 >= @row_cut@ { next }
{ print }
