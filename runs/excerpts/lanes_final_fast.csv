port,direction,worst ps,limit ps,verdict
0,tx,3.0,30,ok
0,rx,17.4,60,ok
1,tx,3.0,30,ok
1,rx,17.4,60,ok
2,tx,3.0,30,ok
2,rx,17.4,60,ok
3,tx,3.0,30,ok
3,rx,17.4,60,ok
4,tx,3.0,30,ok
4,rx,17.4,60,ok
5,tx,3.0,30,ok
5,rx,17.4,60,ok
6,tx,3.0,30,ok
6,rx,17.4,60,ok
7,tx,3.0,30,ok
7,rx,17.4,60,ok
