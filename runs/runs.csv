run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-01,worktree,place,-33.7,-87.0,18.9,,,7387.5
place-02,worktree,place,37.8,0.0,18.8,0.0985,,7397.3
place-03,worktree,place,-20.5,-42.7,18.8,0.0985,,7403.8
place-04,worktree,place,-10.5,-20.5,18.9,0.0995,,7462.6
place-05,dfd78cd,place,105.4,0.0,19.0,,,8856.8
cts-01,worktree,cts,1.6,0.0,15.0,,,9636.2
route-01,worktree,route,82.7,0.0,15.0,0,6,9862.9
route-02,worktree,route,81.8,0.0,15.0,0,0,9902.0
route-03,worktree,finish,20.9,0.0,6.0,0,0,9896.8
signoff-01,f26f9b6,signoff,48.2,0.0,7.2,0,0,9896.8
route-04,worktree,finish,44.8,0.0,5.5,0,0,10054.0
route-05,worktree,finish,24.9,0.0,6.3,0,0,9880.5
route-06,912c314,finish,67.0,0.0,3.2,0,0,9794.7
signoff-02,912c314,signoff,88.3,0.0,5.8,0,0,9794.7
signoff-03,481e7db,signoff,88.3,0.0,5.8,0,0,9794.7
eco-01,41d9309,eco,52.2,0.0,3.1,0,0,9935.3
signoff-eco-01,worktree,signoff,74.0,0.0,5.9,0,0,9935.3
eco-02,db23421,eco,54.9,0.0,3.1,0,0,9937.7
signoff-eco-02,db23421,signoff,76.6,0.0,6.6,0,0,9937.7
release-1.0-ptw,b8f2856,signoff,88.3,0.0,5.8,0,0,9794.7
release-1.0-ptw-eco,b8f2856,signoff,76.6,0.0,6.6,0,0,9937.7
eco-03,9e6ee63,eco,32.5,0.0,2.5,534,0,9943.3
signoff-eco-03,9e6ee63,signoff,57.0,0.0,5.8,0,0,9943.3
eco-04,1bfd71b,eco,13.0,0.0,2.6,279,0,9906.5
signoff-eco-04,1bfd71b,signoff,32.7,0.0,5.8,0,0,9906.5
release-1.1-ptw,3bf917d,signoff,88.3,0.0,5.8,0,0,9794.7
release-1.1-ptw-eco,3bf917d,signoff,32.7,0.0,5.8,0,0,9906.5
eco-05,f6c9309,rectify-trial,,,,,,
release-1.1-recheck-ptw,8600460,signoff,88.3,0.0,5.8,0,0,9794.7
release-1.1-recheck-ptw-eco,8600460,signoff,32.7,0.0,5.8,0,0,9906.5
route-07a,worktree,finish,81.7,0.0,8.2,0,0,9460.5
route-07b,worktree,finish,48.5,0.0,8.3,0,0,9447.7
route-07c,worktree,finish,87.1,0.0,8.3,0,0,9488.8
route-07,93895bd,finish,108.3,0.0,8.6,0,0,9447.1
signoff-04,a017593,signoff-partial,111.8,0.0,8.4,0,0,9447.1
eco-06,a017593,eco,32.1,0.0,8.6,273,0,9551.4
signoff-eco-06,a017593,signoff-partial,62.5,0.0,8.4,0,0,9551.4
route-08,6916c51,finish,73.3,0.0,8.5,0,0,9441.2
signoff-05,6916c51,signoff-partial,89.9,0.0,8.4,0,0,9441.2
eco-07,6916c51,eco,2.9,0.0,8.5,226,0,9553.7
signoff-eco-07,6916c51,signoff-partial-fail,29.6,0.0,8.4,0,0,9553.7
eco-08,fa7ac10,eco,9.7,0.0,8.5,181,0,9557.1
signoff-eco-08,fa7ac10,signoff-partial,35.5,0.0,8.4,0,0,9557.1
release-1.2-702a616-ptw,702a616,signoff-own-check-fail,89.9,0.0,8.4,0,0,9441.2
release-1.2-ptw,3703f73,signoff,89.9,0.0,8.4,0,0,9441.2
release-1.2-ptw-eco,3703f73,signoff,35.5,0.0,8.4,0,0,9557.1
eco-09a,288f593+edits,eco,7.6,0.0,8.5,266,0,9586.8
eco-09b,288f593+edits,eco,2.0,0.0,8.5,285,0,9585.5
eco-09c,288f593+edits,eco,-22.3,-91.9,8.5,3634,0,9591.4
eco-09d,ac429e1,eco,7.2,0.0,8.5,73,0,9585.1
eco-09e,ac429e1+edits,eco,-8.6,,8.5,74,0,
eco-09f,ac429e1+edits,eco,-2.1,-5.4,8.5,82,0,9584.1
eco-09,38c5325,eco,11.4,0.0,8.5,89,0,9586.8
signoff-eco-09,38c5325,signoff-partial,38.0,0.0,8.4,0,0,9586.8
release-1.3-ptw,83a3fe3,signoff,89.9,0.0,8.4,0,0,9441.2
release-1.3-ptw-eco,83a3fe3,signoff,38.0,0.0,8.4,0,0,9586.8
route-09,f2013af,finish,70.5,0.0,9.1,0,0,9493.0
rec-base,8aa9a81+views,signoff,88.2,0.0,9.0,0,0,9493.0
eco-10a,f2013af,eco,-22.8,-348.0,9.2,,0,9619.7
eco-10b,f2013af+edits,eco,-27.7,-203.6,9.1,88,0,9632.9
eco-10c,f2013af+edits,eco,-19.8,-103.5,9.2,39,0,9609.7
eco-10d,f2013af+edits,eco,4.3,0.0,9.1,6,0,9595.0
eco-10,75a5585,eco,7.1,0.0,9.1,1,0,9586.4
rec-eco,75a5585+views,signoff,22.6,0.0,9.0,0,0,9586.4
eco-11,d67575e,eco,3.6,0.0,9.1,7,0,9591.8
eco-11a,d67575e+edits,eco,2.8,0.0,9.1,10,0,9591.1
eco-11b,d67575e+edits,eco,8.1,0.0,9.1,1,0,9592.8
rec-eco11,d67575e,signoff,19.9,0.0,9.0,0,0,9591.8
release-1.4-ptw,d67575e,signoff,88.2,0.0,9.0,0,0,9493.0
release-1.4-ptw-eco,d67575e,signoff,19.9,0.0,9.0,0,0,9591.8
