# expect: no congestion report
s/Final congestion report/Congestion/
